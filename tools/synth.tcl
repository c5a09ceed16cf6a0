# gatesyn settings for both levels, run before the design is linked

# Keep every register of the RTL, constant and duplicate ones too, so that
# the RTL check at sign-off can pair them with the netlist.
set_register_policy keep
set_keep_registers

# No register may hold its complement, or equivalence checks fail.
set_design_rules -same_polarity

# The constraints source signoff's helper for their port budgets, which lies
# outside the folders that read_sdc may read. Reading them here opens that
# folder for the flow's own read_sdc that follows.
read_sdc -read_dir /opt/signoff $::env(SDC_FILE)
