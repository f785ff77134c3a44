# Extraction of the routed database for the ECO
source $::env(FLOW_LIB)/common.tcl
load_stage route
extract_spef eco_before
