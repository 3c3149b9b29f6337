# Quad chip Metal5 fill

source($input)
verbose(true)
deep

# Fill inside the seal ring, away from the SRAM arrays and the pad cells
# Release 1.x leaves Metal5 to the kit's fill. On the quad die, release run 12 read 23.4% and 24.9%
# in the 800 um windows at (1200, 1200) and (1600, 1200) against the 25% minimum, which hold the
# strip's rows at the core's centre, so the chip's own fill covers Metal5 over the rows as it does
# Metal2 to Metal4.
rows = extent("sg13g2_*") - extent("sg13g2_IOPad*") - extent("sg13g2_Corner") - extent("sg13g2_Filler*")
pads = extent("sg13g2_IOPad*") + extent("sg13g2_Corner") + extent("sg13g2_Filler*") + extent("bondpad*")
arrays = extent("RM_IHPSG13_*_bm_bist").sized(2.0)
blocked = arrays + pads + input(26, 0).sized(1.0) + input(160, 0)
inside = input(39, 0).holes - blocked

# Place 1 um squares over the rows, 0.42 um from each other and from every other Metal5 shape
shapes = input(67, 0) + input(67, 2) + input(67, 22) + input(67, 23) + input(67, 24)
small = fill_pattern("fec_fill_metal5").shape(67, 22, box(0.0, 0.0, 1.0, 1.0))
small.origin(-0.42, -0.42)
small.dim(1.84, 1.84)
left = ((inside & rows) - shapes).fill_with_left(small, hstep(1.42), vstep(1.42))
left.fill(small, hstep(1.42), vstep(1.42), auto_origin)
log("Metal fill: metal5 done")

# Write the result
source.layout.write($output)
log("Metal fill: wrote #{$output}")
