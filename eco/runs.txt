+test=factor +stall=1 +seed=4
+test=factor_sweep
+test=factor_sweep +stall=1 +seed=5
+test=factor_reset
+test=factor_reset +stall=1 +seed=6
