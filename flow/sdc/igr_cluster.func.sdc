# Ingress cluster, func mode
set sdc_mode func
source flow/sdc/igr_cluster.sdc
