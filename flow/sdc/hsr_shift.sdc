set sdc_mode shift
source flow/sdc/hsr.sdc
