# The new cases of release 1.2 (doc/design_review.rst G1 to G4): test script | the start of the line
# that reports the case failing on release 1.1's RTL with eco/tests.patch (FAIL, or XFAIL for a
# listed miss that fails on 1.2 as well)
tests/unit/lane/run.sh|lane_map_tb (
tests/unit/lane/run.sh|dropped_flit_tb (
tests/unit/lane/run.sh|dropped_flit_in_step
tests/unit/lane/run.sh|relock_tb (
tests/unit/lane/run.sh|relock_tb power-up 1110, word clock late
tests/unit/lane/run.sh|relock_tb, messages after a core reset
tests/unit/flit/run.sh|tb_replay
tests/unit/trace/run.sh|tb_xtrig_reset
tests/bench/run.sh|test=ahbcsr
