# Ingress cluster, func mode with the core clock cut to 100 ps
set sdc_mode func
source flow/sdc/igr_cluster.sdc

# Redefine the core clock at a period that no path meets, so that flat timing must fail
create_clock -name clk_core -period 100 [get_ports clk_core]
