# Port partition, the flow's own mode
set sdc_mode flow
source flow/sdc/igr_port.sdc
