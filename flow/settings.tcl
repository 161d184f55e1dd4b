# Numbers that the floorplan scripts use and scripts/check_floorplan.py holds
# the layout to. Lengths in um. One "set NAME VALUE" a line.

# RUN
set thread_count 8

# OUTLINE
# Set from the routed area of run R3, the first layout of the RTL with
# the packet, lookup-turn and follower changes: standard cells, taps and
# macros take 36,036 um2 (scripts/utilization.py), so 62% needs a core of
# 58,123 um2, 264.1 x 220.1 um at 1.2:1 wider east-west. On the site grid
# that is 4,891 sites by 815 rows (58,118 um2, 62.0%), and with the margin
# the die is 266.274 x 222.210 um (59,169 um2).
set core_width 264.114              ;# 4,891 sites of 0.054
set core_height 220.050             ;# 815 rows of 0.270
set core_aspect 1.2                 ;# width over height
set core_margin 1.08                ;# core to die on every side, four rows
set utilization_target 0.62         ;# cells, taps and macros over the core, after routing
set utilization_tolerance 0.005     ;# half a point either way, for a small netlist change and no more

# MACROS
set north_strip 30.0                ;# port A boundary logic above the macro rows
set west_strip 25.0                 ;# port B boundary and ring node
set east_strip 30.0                 ;# NoC boundary, response ingress and packetizer
set pin_channel 6.0                 ;# between the pin edges of a facing pair
set macro_halo 2.0                  ;# no rows this close to a macro
set macro_orientations {R0 MY}      ;# pins on M4 at the left or the right edge

# PINS
set corner_pin_span 40.0            ;# clock, reset and test pins from the south-west corner

# LAYERS
set signal_layers {M2 M7}
set clock_layers {M4 M7}
set power_only_layers {M8 M9}

# PLACEMENT
set place_density 0.68
