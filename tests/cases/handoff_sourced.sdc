# Hand-off check case: a mode's file that sources the project's constraints
set sdc_mode func
source flow/sdc/igr_port.sdc
