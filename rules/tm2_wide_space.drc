# ------------------------------------------------------------------------------
# tm2_wide_space.drc  TopMetal2 space beside wide lines
# ------------------------------------------------------------------------------

source($input, $top_cell)
report("TopMetal2 space beside wide lines", $report)

# ==============================================================================
# TM2.bR
# ==============================================================================

# A line wider than 5 um needs 5 um of space over a parallel run of more than
# 50 um. The kit's deck runs this check shielded, and because the wide part is
# drawn from the same layer it hides every pair, so it runs transparent here.
# Two wide lines are found from both sides, so each marker is the merged gap.
topmetal2 = polygons(134, 0)
inductor  = polygons(27, 0)

wide  = topmetal2.not(inductor).sized(-2.5.um).sized(2.5.um)
pairs = topmetal2.sep(wide, 5.0.um, projection, projection_limits(50.001.um, nil), transparent)

pairs.polygons.merged.output("TM2.bR", "Min. TopMetal2 space beside a line wider than 5.0 um " \
                             "over a run of more than 50.0 um: 5.0 um")
