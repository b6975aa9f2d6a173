# Place and route tool
PNR ?= laypnr -exit

# Hooks: the tool's own commands and options under plain names, sourced by the flow scripts
export LAYOUT_HOOKS ?= tools/layout_hooks.tcl
