# Ingress cluster, capture mode
set sdc_mode capture
source flow/sdc/igr_cluster.sdc
