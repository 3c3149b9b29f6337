# Chip Metal2 and Metal3 fill

source($input)
verbose(true)
deep

# Fill inside the seal ring, away from the SRAM arrays and the pad cells
# The kit's fill, which follows, fills Metal2 and Metal3 at about 49% in the open and left the
# routed rows near 15%, so that 800 um windows over the partitions' logic and the chip's east rows
# fell below the 25% minimum. Its squares stand 1.5 um apart, where the rules ask for 0.42.
rows = extent("sg13g2_*") - extent("sg13g2_IOPad*") - extent("sg13g2_Corner") - extent("sg13g2_Filler*")
pads = extent("sg13g2_IOPad*") + extent("sg13g2_Corner") + extent("sg13g2_Filler*") + extent("bondpad*")
arrays = extent("RM_IHPSG13_*_bm_bist").sized(2.0)
blocked = arrays + pads + input(26, 0).sized(1.0) + input(160, 0)
inside = input(39, 0).holes - blocked
open = inside - rows

# Place squares 0.42 um from each other and from every other shape of their layer
# Each square's footprint reaches 0.42 um beyond it. The open areas take 2 um squares (68%). The
# rows take 1 um squares, with a second pass on a grid of its own for each gap that the first
# pass's fixed grid left between the wires.
[[10, "metal2"], [30, "metal3"]].each do |number, name|
  shapes = input(number, 0) + input(number, 2) + input(number, 22) + input(number, 23) + input(number, 24)
  large = fill_pattern("fec_fill_#{name}_large").shape(number, 22, box(0.0, 0.0, 2.0, 2.0))
  large.origin(-0.42, -0.42)
  large.dim(2.84, 2.84)
  small = fill_pattern("fec_fill_#{name}").shape(number, 22, box(0.0, 0.0, 1.0, 1.0))
  small.origin(-0.42, -0.42)
  small.dim(1.84, 1.84)
  left = (open - shapes).fill_with_left(large, hstep(2.42), vstep(2.42))
  left = (left + ((inside & rows) - shapes)).fill_with_left(small, hstep(1.42), vstep(1.42))
  left.fill(small, hstep(1.42), vstep(1.42), auto_origin)
  log("Metal fill: #{name} done")
end

# Write the result
source.layout.write($output)
log("Metal fill: wrote #{$output}")
