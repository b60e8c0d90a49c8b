# Scan shift mode of ici, both clocks at 40 ns
set sdc_mode shift
source constraints/ici_common.sdc
