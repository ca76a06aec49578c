# laypnr's own tree options: the skew bound, and buffers without inverters
lappend ::cts_options -max_skew $::clock_skew_limit -no_inverters
