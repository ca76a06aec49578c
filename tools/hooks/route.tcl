# laypnr's own finish of the route, which opens rings of wire, then its trace
# of the routed metal for opens, dead ends, rings and joints
finish_route
set ::wiring_faults [check_wiring -verbose]
