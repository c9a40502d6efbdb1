set sdc_mode func
source flow/sdc/hsr.sdc
