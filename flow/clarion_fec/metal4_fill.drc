# Chip Metal4 fill of release 1.1

source($input)
verbose(true)
deep

# Fill inside the seal ring, away from the SRAM arrays and the pad cells
# Release 1.0 left Metal4 to the kit's fill. With the ECO'd partition, the 800 um window at
# (1600, 1200) read 24.96% against the 25% minimum, where the rows below it carried 13% before the
# kit's fill, so the chip's own fill covers Metal4 over the rows as it does Metal2 and Metal3.
rows = extent("sg13g2_*") - extent("sg13g2_IOPad*") - extent("sg13g2_Corner") - extent("sg13g2_Filler*")
pads = extent("sg13g2_IOPad*") + extent("sg13g2_Corner") + extent("sg13g2_Filler*") + extent("bondpad*")
arrays = extent("RM_IHPSG13_*_bm_bist").sized(2.0)
blocked = arrays + pads + input(26, 0).sized(1.0) + input(160, 0)
inside = input(39, 0).holes - blocked

# Place 1 um squares over the rows, 0.42 um from each other and from every other Metal4 shape
# The open areas stay with the kit's fill, which keeps the global Metal4 density well under its 60%
# limit (57% with 2 um squares in the open as well, before the kit's fill).
shapes = input(50, 0) + input(50, 2) + input(50, 22) + input(50, 23) + input(50, 24)
small = fill_pattern("fec_fill_metal4").shape(50, 22, box(0.0, 0.0, 1.0, 1.0))
small.origin(-0.42, -0.42)
small.dim(1.84, 1.84)
left = ((inside & rows) - shapes).fill_with_left(small, hstep(1.42), vstep(1.42))
left.fill(small, hstep(1.42), vstep(1.42), auto_origin)
log("Metal fill: metal4 done")

# Write the result
source.layout.write($output)
log("Metal fill: wrote #{$output}")
