# Extracted timing at each corner, then the clock report over the routed tree
source [file join [file dirname [info script]] final_post.tcl]
source [file join [file dirname [info script]] top_clock_report.tcl]
