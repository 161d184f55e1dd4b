set core_aspect 1.2
set utilization_target 0.62
set utilization_tolerance 0.005
set macro_halo 2.0
set macro_orientations {R0 R90}
set corner_pin_span 40.0
set signal_layers {M2 M8}
set power_only_layers {M8 M9}
