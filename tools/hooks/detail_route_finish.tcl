# MARKERS AND WIRING
set violations [finish_route]
puts "router violations left: $violations"
check_wiring
