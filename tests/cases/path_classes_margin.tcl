# A control class margin of 1000 ps, which no class of a 640 ps clock can hold, so the path
# report must fail every control class in the functional mode.
set control_margin 1000.0
