# DERATES
# The specification's 5% on-chip variation is set here too, so that no SDC can loosen it. The SDC's
# own derates on cell types (the SRAMs' 10%) stay, since they rank above these.
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay
