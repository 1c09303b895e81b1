# Limits far below the block's figures, which the measurement must fail
set slvt_limit 1.0
set hold_buffer_limit 0.5
set insertion_limit 150.0
set skew_limit 20.0
