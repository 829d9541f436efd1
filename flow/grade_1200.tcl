# Layout settings of the 1,200 MHz grade
