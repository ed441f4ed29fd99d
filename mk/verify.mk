# Four-state reset check in Icarus Verilog

XSIM_RTL ?= rtl
XSIM_BUILD ?= build/xsim

.PHONY: xsim

xsim:
	scripts/xsim/run.sh $(XSIM_RTL) $(XSIM_BUILD)
