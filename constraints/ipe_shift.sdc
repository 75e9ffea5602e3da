set core_period 10000
set ring_period 10000
set scan_delay 4000

source [file join [file dirname [info script]] ipe_common.sdc]
