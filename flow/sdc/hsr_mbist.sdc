set sdc_mode mbist
source flow/sdc/hsr.sdc
