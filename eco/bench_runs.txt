# bench runs of the final drop, added to each level's base runs
+test=forward +seed=14
