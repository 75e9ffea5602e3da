set core_period 1111
set ring_period 10000

# scan ports have no budget of their own in this mode, so they take the result port's
set scan_delay 450

source [file join [file dirname [info script]] ipe_common.sdc]
