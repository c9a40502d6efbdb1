set sdc_mode flow
source flow/sdc/hsr_pipe.sdc
