set clock_period 10000
set shifting 1
source [file join [file dirname [info script]] txm_tile_common.sdc]
