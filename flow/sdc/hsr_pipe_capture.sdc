set sdc_mode capture
source flow/sdc/hsr_pipe.sdc
