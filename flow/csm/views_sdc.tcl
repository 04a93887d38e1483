set mode $::env(VIEW_MODE)
source flow/csm/views_setup.tcl

write_sdc -no_timestamp $out/csm_$mode.sdc
