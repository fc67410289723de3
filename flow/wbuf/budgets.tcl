# Top: the port budgets, read as sign-off reads them
#
# The input and output budgets count from the register nearest the mean
# clock arrival (at_mean_arrival in wbuf.sdc). That register is chosen once,
# when the SDC is read, on the wires and corners loaded at that moment, and
# it is the one nearest the mean at every loaded corner at once. Sign-off
# loads one corner a run and reads the extracted wires before the SDC. A
# stage therefore reads its SPEF, or estimates its wires, before it reads
# the SDC, and a stage that must see exactly sign-off's budgets loads one
# corner alone (setup_corner.tcl, hold_corner.tcl). Each stage logs the
# register that it chose.
proc read_budgets {} {
  read_sdc_checked $::env(TOP_DIR)/flow/wbuf/wbuf.sdc
  foreach name [lsort [array names ::clock_arrival::chosen]] {
    lassign [split $name ,] clock pin
    puts "Budgets: $clock counts from $pin"
  }
}
