# Kinvara-LZC

include $(sort $(wildcard flow/make/*.mk))
