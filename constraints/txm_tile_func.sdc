set clock_period 1000
set shifting 0
source [file join [file dirname [info script]] txm_tile_common.sdc]
