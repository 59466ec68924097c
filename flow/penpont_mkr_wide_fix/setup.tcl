# release 1.3's outline, pins, clocks, constraints and flow settings
source flow/penpont_mkr_wide/setup.tcl

# Release 1.3's 397 rows are kept, so that the repaired block replaces it at the top without a new outline or pin
# places. Its netlist comes out 27 um2 smaller, for which 54% is nearest to 396 rows, and 53.8% to 397.
set core_utilization 0.538

# constraints, release 1.0's
set sdc_func constraints/penpont_mkr_func.sdc
set sdc_shift constraints/penpont_mkr_shift.sdc

# the outline's limits are the wide derivative's
set limits_design penpont_mkr_wide
