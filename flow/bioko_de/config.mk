# partition settings for the Makefile
MACROS_bioko_de := $(if $(BANKS),fakeram7_256x256,fakeram_256x128)
# the functional mode drives the flow
SDC_bioko_de := constraints/bioko_de.func.sdc
# layout stages leave scan_en free, so that repair buffers it
FLOW_SDC_bioko_de := constraints/bioko_de.flow.sdc
