# the 1.475 GHz speed bin, for its sign-off on the same layout
set core_period 678
set fab_period 1000
set mgmt_period 4000

# scan shift is off in functional operation
set scan_enable 0

source constraints/rru_common.sdc
