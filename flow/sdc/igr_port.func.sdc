# Port partition, func mode
set sdc_mode func
source flow/sdc/igr_port.sdc
