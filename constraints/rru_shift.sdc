set core_period 5000
set fab_period 5000
set mgmt_period 5000

# every chain shifts with scan_en held high
set scan_enable 1

source constraints/rru_common.sdc
