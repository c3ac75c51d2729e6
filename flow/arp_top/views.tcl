source flow/arp_top/flat.tcl

write_timing_model -library_name arp_top_$corner $::env(VIEW_DIR)/arp_top_$corner.lib
