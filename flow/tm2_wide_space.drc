# TopMetal2 space beside wide lines
# The kit's layout rules, TopMetal2, rule TM2.bR: where at least one of two TopMetal2 lines is wider than 5.0 um and they run side by side for more than 50.0 um, they keep at least 5.0 um apart. The kit marks the rule as recommended, and its sign-off deck leaves recommended rules out, so this script is the chip's check of it. The rule is not checked inside inductor (IND) regions; the chip draws no inductor, so an IND shape stops the check instead of hiding a space from it.
# Run by the sign-off command as an own deck (input and report given), and by scripts/tm2_wide_space_cases.py on the cases of tests/cases/tm2_wide_space.json.

source($input, $top_cell)
report("TopMetal2 space beside wide lines", $report)
deep

topmetal2 = input(134, 0)
inductor = input(27, 0)
if topmetal2.is_empty?
  raise "tm2_wide_space: #{$input} has no TopMetal2 drawing (134/0)"
end
if !inductor.is_empty?
  raise "tm2_wide_space: #{$input} draws IND (27/0), which this check does not handle"
end

# Wide parts: what survives shrinking by half of 5.0 um and growing back, so a line of exactly 5.0 um is not wide
wide = topmetal2.sized(-2.5.um).sized(2.5.um)

# Any TopMetal2 edge closer than 5.0 um to a wide part's edge over a shared run of more than 50.0 um (one database unit over)
# The check is transparent: by default a pair whose space another edge lies on is not reported, and the coincident edges of a wide line and its own wide part would hide every pair of two wide lines. No line can lie wholly within a 5.0 um space, which would need 2.0 um of width and two 2.0 um spaces (TM2.a, TM2.b), so no pair is reported that a line between would excuse. Each pair of two wide lines is found from both sides, so the markers are the merged spaces, one for each space found.
spaces = topmetal2.separation(wide, 5.0.um, projection, transparent, projection_limits(50.001.um, nil))
spaces.polygons.merged.output("TM2.bR", "TopMetal2 lines wider than 5.0 um keep 5.0 um from other TopMetal2 over a parallel run of more than 50.0 um")
