# Back-end settings of the compact derivative, on top of the base's (flow/backend_settings.tcl)
