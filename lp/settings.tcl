# Layout settings of the low-power derivative, on top of the base's
