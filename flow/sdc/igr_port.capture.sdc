# Port partition, capture mode
set sdc_mode capture
source flow/sdc/igr_port.sdc
