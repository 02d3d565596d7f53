# Pin-access probe of the top: runs the detailed router's pin access alone on a top database and
# reports, among its counts, the macro pins without an access point (#macroNoAp). Run from the
# repository's root with the top's environment, for example:
#   PROBE_ODB=build/top/4_cts.odb FLOW_HOME=$FLOW_HOME TOP_VIEWS=build/top/views TOP_BUILD=build/top \
#   TOP_SDC=sdc/squilla_wbx.sdc openroad -no_init -no_splash -threads 3 -exit scripts/pin_access_probe.tcl
source flow/top/load.tcl
read_db $::env(PROBE_ODB)
set_routing_resources
pin_access -verbose 1
puts "probe done"
