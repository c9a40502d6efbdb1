set sdc_mode func
source flow/sdc/hsr_pipe.sdc
