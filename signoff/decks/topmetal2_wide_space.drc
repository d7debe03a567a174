source($input, $top_cell)
report("TopMetal2 space beside a wide line", $report)

# LAYERS
topmetal2 = polygons(134, 0)
inductor = polygons(27, 0)
lines = topmetal2 - inductor

# TM2.bR
# The edges are transparent, since with shielding a wide line's own edge hides
# every other wide line beside it. A pair of wide lines is reported from both sides.
wide_width = 5.0
wide_space = 5.0
parallel_run = 50.0
wide = lines.sized(-(wide_width / 2).um).sized((wide_width / 2).um)
lines.sep(wide, wide_space.um, projection_limits((parallel_run + 0.001).um, nil), transparent).output(
  "TM2.bR", "Min. space beside a TopMetal2 line wider than #{wide_width} um, over a parallel run of more than #{parallel_run} um, is #{wide_space} um")
