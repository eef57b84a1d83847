# bench runs of the final drop, in place of the base runs: every base test and the forwarding tests
+test=workload +seed=1
+test=latency,store_age,lookup_copy,age_order,free_grant +seed=2
+test=stores +seed=3
+test=fills,fill_copies,tag_bits +seed=4
+test=notice,victim_order +seed=5
+test=reload_hits +seed=6
+test=backpressure +seed=7
+test=errors,mixed_errors +seed=8
+test=bridge_reset,way_disable,apb_reset,apb_first +seed=11
+test=core_reset,log_reset,reset_pulse +seed=10
+test=models,castout_wait,store_order,upgrade,poison_code +seed=13
+test=forward_race,forward_pair,forward_stores,forward_stale,forward_poison,forward_backpressure,forward_reset,forward_traffic +seed=14
