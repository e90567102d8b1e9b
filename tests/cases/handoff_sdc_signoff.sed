1a\
source /opt/signoff/sdc.tcl
