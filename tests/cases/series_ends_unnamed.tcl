# The reference for run44 without its first end, as if a later layout had brought a new control
# end under the series bar, so the path report must fail on that end alone.
set series_dropped [lindex $series_named 0]
set series_named [lrange $series_named 1 end]
