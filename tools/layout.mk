# Router binary of the layout flow (laypnr takes OpenROAD's commands and Tcl)

ROUTER = /usr/local/bin/laypnr
ROUTER_SETTINGS = OPENROAD_EXE=$(ROUTER)
