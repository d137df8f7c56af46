# Lane partition, scan shift, with the lane's 200 MHz shift clock
set lane_mode shift
source [file join [file dirname [info script]] sju_lane_common.sdc]
