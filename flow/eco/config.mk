# the top's own configuration, on the patched copy of the RTL
include $(dir $(lastword $(MAKEFILE_LIST)))../top/config.mk

ECO_RTL = $(FRESHET_ROOT)/build/eco/rtl
export VERILOG_FILES = $(filter-out $(PARTITION_SOURCES:%=$(ECO_RTL)/%.sv),$(sort $(wildcard $(ECO_RTL)/*.sv)))
