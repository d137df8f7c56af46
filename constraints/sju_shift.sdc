# Top level, scan shift with the five staggered group clocks
set top_mode shift
source [file join [file dirname [info script]] sju_common.sdc]
