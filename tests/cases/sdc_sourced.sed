/^# PORT BUDGETS$/a\
source /opt/signoff/sdc.tcl
