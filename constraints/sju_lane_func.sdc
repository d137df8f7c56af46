# Lane partition, functional mode
set lane_mode func
source [file join [file dirname [info script]] sju_lane_common.sdc]
