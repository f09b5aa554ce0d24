# Writes the netlist of a database after clock tree synthesis, with its parasitics estimated from
# placement as a SPEF, for tests/resets/run.sh. The reset nets and the clock tree then have their
# buffers and their delays before routing.
#   CTS_RESULTS=build/flow/results/ihp-sg13g2/griffon_bre/base CTS_OUT=build/cts_netlist \
#     openroad -no_splash -threads 1 -exit tests/resets/cts_netlist.tcl
foreach name {CTS_RESULTS CTS_OUT FLOW_HOME PDK_ROOT} {
  if {![info exists ::env($name)]} {
    puts "cts_netlist: $name is not set"
    exit 1
  }
}
set results $::env(CTS_RESULTS)
set out $::env(CTS_OUT)
file mkdir $out
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro {RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist} {
  read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}
read_db $results/4_cts.odb
read_sdc $results/4_cts.sdc
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
estimate_parasitics -placement -spef_file $out/griffon_bre_cts.spef
write_verilog $out/griffon_bre_cts.v
