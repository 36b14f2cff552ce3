# Limits far below any built tree, so that every corner and mode must miss
set latency_max_ns 0.05
set skew_max_ns 0.005
set slew_max_ns 0.01
