# Ingress cluster, shift mode
set sdc_mode shift
source flow/sdc/igr_cluster.sdc
