# Port partition, shift mode
set sdc_mode shift
source flow/sdc/igr_port.sdc
