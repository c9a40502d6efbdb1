set sdc_mode mbist
source flow/sdc/hsr_pipe.sdc
