# Synthesis of the patched copy for release 1.2

include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

export VERILOG_FILES = $(sort $(wildcard $(PROJECT_ROOT)/build/eco/source/rtl/*.v))
