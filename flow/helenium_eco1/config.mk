# the top after its first ECO: the frozen top's settings, in a work folder of its own
include $(dir $(lastword $(MAKEFILE_LIST)))../helenium/config.mk
