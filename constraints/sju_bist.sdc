# Top level, memory BIST
set top_mode bist
source [file join [file dirname [info script]] sju_common.sdc]
