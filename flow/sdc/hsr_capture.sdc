set sdc_mode capture
source flow/sdc/hsr.sdc
