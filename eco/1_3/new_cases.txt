# The new cases of release 1.3 (doc/design_review.rst G1 to G3, H1 and H2): test script | the start
# of the line that reports the case failing on release 1.2's RTL with eco/1_3/tests.patch
# (tools/eco_cases_on_1_2.sh, make eco-cases-on-1-2)
tests/unit/lane/run.sh|lane_map_tb (
tests/unit/lane/run.sh|dropped_flit_tb (
tests/unit/lane/run.sh|dropped_flit_in_step (
tests/unit/lane/run.sh|relock_tb, messages after a core reset
tests/unit/lane/run.sh|relock_tb, messages across the end of a core reset
tests/unit/lane/run.sh|relock_tb, H1, retrain exits near relock after a core reset
tests/unit/lane/run.sh|relock_tb, retrain exits across lock's rise after a core reset
tests/unit/lane/run.sh|relock_tb, power-up from random state 1, message at the reset's end
tests/unit/framing/run.sh|framing_tb (
tests/unit/flit/run.sh|tb_replay (
tests/unit/flit/run.sh|tb_replay case h2_crc_failed_while_armed
tests/unit/flit/run.sh|tb_replay case two_crc_failed_while_armed
tests/unit/flit/run.sh|tb_replay case three_crc_failed_while_armed
tests/unit/flit/run.sh|tb_replay case crc_failed_while_armed_nak_before_good
tests/unit/flit/run.sh|tb_replay case failed_replay_while_armed
tests/unit/flit/run.sh|tb_replay case drops_not_armed
tests/unit/flit/run.sh|tb_replay case drops_armed
tests/unit/flit/run.sh|tb_replay case drops_next_to_crc_failures
tests/unit/flit/run.sh|tb_replay case drop_beats_back_to_back
tests/unit/flit/run.sh|tb_replay case replay_right_after_a_drop
tests/bench/run.sh|test=replay
tests/bench/run.sh|test=ahbcsr
