# Functional mode of ici
set sdc_mode func
source constraints/ici_common.sdc
