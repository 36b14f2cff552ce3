# SETUP REPAIR AFTER PLACEMENT
# The stock placement step repairs slew and load only. Setup is repaired here,
# before legalization, against the project's SDC as it stands, so that the
# placed figure is the one the clock tree step starts from.
read_sdc $::env(FLOW_SDC_FILE)
estimate_parasitics -placement
repair_timing -setup -repair_tns $::env(PLACE_REPAIR_TNS) -verbose
