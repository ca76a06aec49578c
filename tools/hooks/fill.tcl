# laypnr's router checks the routed layout without routing
detailed_route -check_only -output_drc $::drc_report
