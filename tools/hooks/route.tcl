# The router's own mending of the markers that detailed routing left. It returns the count
# that remains, which the route stage then reads in place of its report.
set ::route_violations [finish_route]
