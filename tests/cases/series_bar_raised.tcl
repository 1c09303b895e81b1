# A bar 30 ps higher, as if a costlier spare kind had come into use, brings control ends under it
# that the reference does not name, so the path report must fail on each of them.
set series_bar [expr {$series_bar + 30.0}]
