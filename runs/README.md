# Runs of append_reorder

Each row is one run that decided something. Slack is at the SS corner on
core_clk with ideal clocks, 5% OCV, 10% macro derate and the specification's
uncertainty; hold is judged only after the clock tree, so it is not given
for placement runs. No run has reached routing, so overflow and DRC counts
do not exist yet. Area is the placed standard-cell area from the placer's
report.

| Run | Commit | Stage reached | WALKERS | Cells (synth) | WNS (ns) | TNS (ns) | Hold | Overflow | DRC | Area (um2) | Record |
|---|---|---|---|---|---|---|---|---|---|---|---|
| bench-01 | d14cec6 | bench | 16 | | | | | | | | bench.rst |
| bench-02 | ac3006d | bench | 16 | | | | | | | | bench.rst |
| bench-03 | df94e4d | bench | 10 | | | | | | | | bench.rst |
| synth-01 | d14cec6 (working copy) | synthesis | 16 | 102,545 | | | | | | 14,920 (synth) | place.rst |
| place-01 | d14cec6 (working copy) | placement | 16 | 102,545 | -0.045 | -11.03 | not run | not run | not run | 37,203 | place.rst |
| synth-02 | c83e861 | synthesis | 10 | 96,911 | | | | | | 14,244 (synth) | place.rst |
| place-02 | between c83e861 and df94e4d (working copy) | placement | 10 | 96,901 | -0.018 | -0.025 | not run | not run | not run | 36,378 | place.rst |
| place-03 | 93248ee (clean clone, as CI) | placement | 10 | 96,901 | -0.018 | -0.025 | not run | not run | not run | 36,378 | place.rst |

The figures of the sign-off command's own checks (`lock`, `design`,
`bench`, `coverage`, `mutants`) are in bench.rst.
