# Top abstract and timing view

# Load one corner only, so that its view holds that corner's delays alone
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_db $::env(VIEW_ODB)
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(VIEW_SPEF)
puts "views: [[ord::get_db_block] getName] from $::env(VIEW_ODB) with $::env(VIEW_SPEF)"

# Write the view
write_timing_model -library_name nra_$::env(VIEW_CORNER) -cell_name nra $::env(VIEW_LIB)
puts "views: wrote $::env(VIEW_LIB)"

# Write the abstract from the slow session
if {[info exists ::env(VIEW_LEF)] && $::env(VIEW_LEF) ne ""} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
  puts "views: wrote $::env(VIEW_LEF)"
}
