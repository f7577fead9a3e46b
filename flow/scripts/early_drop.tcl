# Early static drop of one supply net of a placed floorplan
# The cells take the power that timing gives them at the default toggle rate, and the macros
# and hardened blocks the power that the specification assumes for them.
# Settings from the environment: DROP_NET, DROP_VOLTS, DROP_LIBS, DROP_DB, DROP_SDC,
# DROP_MACRO_WATTS (master and watts, in pairs), DROP_SOURCES (a source file, or empty to feed
# the net over its pins), DROP_LAYER_RC (scripts of layer resistances) and DROP_OUT.

foreach lib $::env(DROP_LIBS) {
  read_liberty $lib
}
read_db $::env(DROP_DB)
read_sdc $::env(DROP_SDC)
foreach script $::env(DROP_LAYER_RC) {
  source $script
}
estimate_parasitics -placement

# assumed power of macros and blocks
set block [ord::get_db_block]
set assigned 0
foreach {master watts} $::env(DROP_MACRO_WATTS) {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      set_pdnsim_inst_power -inst [$inst getName] -power $watts
      incr assigned
    }
  }
}
puts "early drop: $assigned macro and block instances at their assumed power"

foreach net [$block getNets] {
  if {[$net getSigType] eq "POWER"} {
    set_pdnsim_net_voltage -net [$net getName] -voltage $::env(DROP_VOLTS)
  } elseif {[$net getSigType] eq "GROUND"} {
    set_pdnsim_net_voltage -net [$net getName] -voltage 0
  }
}

set net $::env(DROP_NET)
set options [list -net $net -voltage_file $::env(DROP_OUT)/$net.voltage.csv]
if {$::env(DROP_SOURCES) ne ""} {
  lappend options -vsrc $::env(DROP_SOURCES)
}
analyze_power_grid {*}$options
