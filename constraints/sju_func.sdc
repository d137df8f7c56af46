# Top level, functional mode
set top_mode func
source [file join [file dirname [info script]] sju_common.sdc]
