# Target that the design misses
set utilization 0.55

# Signal range that reaches M8
set signal_layers M2-M8
