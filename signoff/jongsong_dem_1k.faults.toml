# OWN CHECKS ON BAD INPUTS (derivative): to be written
