# Place and route tool
PNR ?= laypnr -exit
