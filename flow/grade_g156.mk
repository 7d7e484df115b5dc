# Layout settings of the 156 MHz speed grade that differ from the base's
