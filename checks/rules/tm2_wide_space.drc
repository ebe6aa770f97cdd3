# TopMetal2 beside a wide line, as the kit's rule TM2.bR states it: where a
# TopMetal2 line is wider than 5.0 um, other TopMetal2 keeps 5.0 um from it
# over any parallel run of more than 50.0 um. The kit's main deck as
# installed reports no marker for two such lines 4 um apart, so this rule
# stands beside it. Sign-off runs it on the final GDS (items
# own/tm2_wide_space/TM2.bR); make check-own-rules-bad runs it on a GDS that
# breaks it.
source($input, $top_cell)
report("TopMetal2 wide-line space", $report)
deep

metal = polygons(134, 0)
wide = metal.sized(-2.5.um).sized(2.5.um)
gaps = metal.space(5.0.um, projection, projection_limits(50.001.um, nil))
gaps.polygons.interacting(wide).output("TM2.bR",
  "Min. space beside a TopMetal2 line wider than 5.0 um, over a parallel run of more than 50.0 um, is 5.0 um")
