# Lane partition, memory BIST
set lane_mode bist
source [file join [file dirname [info script]] sju_lane_common.sdc]
