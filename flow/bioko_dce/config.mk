# top settings for the Makefile
MACROS_bioko_dce := fakeram7_128x64 fakeram7_64x28
# the functional mode drives the flow
SDC_bioko_dce := constraints/bioko_dce.func.sdc
# layout stages leave scan_en free, so that repair buffers it
FLOW_SDC_bioko_dce := constraints/bioko_dce.flow.sdc
# the stage of the partition that the top takes its views from: the routed
# partition; continuous integration places the top on the placed one
DE_ABSTRACT_STAGE ?= final
