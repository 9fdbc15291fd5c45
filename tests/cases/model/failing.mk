# Model configurations that must fail

# Each switches off one rule of the specification and must report the counterexample that the rule prevents
protocol_failing := protocol_fill_overtaken protocol_writeback_through_filter protocol_no_generation \
                    protocol_credits_at_reset protocol_grant_on_return protocol_grant_before_clear

protocol_fill_overtaken_settings := CLUSTER_COUNT=2 FILL_ORDER=false
protocol_fill_overtaken_expect := invariant "every held line is tracked" failed
protocol_writeback_through_filter_settings := CLUSTER_COUNT=2 WRITEBACK_BUFFER=false
protocol_writeback_through_filter_expect := deadlock
protocol_no_generation_settings := CLUSTER_COUNT=2 GENERATION_CHECK=false
protocol_no_generation_expect := invariant "every held line is tracked" failed
protocol_credits_at_reset_settings := CLUSTER_COUNT=2 SLICE_GRANTS_QRSP=false
protocol_credits_at_reset_expect := invariant "the query-response credits add up" failed
protocol_grant_on_return_settings := CLUSTER_COUNT=2 QRSP_CREDITS=2 GRANT_SKIPS_RETURN=false
protocol_grant_on_return_expect := invariant "the query-response credits add up" failed
protocol_grant_before_clear_settings := CLUSTER_COUNT=2 GRANT_AFTER_CLEAR=false
protocol_grant_before_clear_expect := invariant "the query-response credits add up" failed

pipeline_failing := pipeline_one_write_row pipeline_input_overtakes_wait

pipeline_one_write_row_settings := RESERVE_WRITE_ROW=false WRITE_ROWS=1
pipeline_one_write_row_expect := invariant "the observed set holds the reference row unless a newer row waits" failed
pipeline_input_overtakes_wait_settings := INPUT_CHECKS_WAIT=false
pipeline_input_overtakes_wait_expect := request changed its set ahead of an older one
