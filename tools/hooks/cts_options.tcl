lappend cts_options -max_skew $::env(CTS_MAX_SKEW)
