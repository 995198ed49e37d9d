# top settings for the Makefile
MACROS_bioko_dce := fakeram7_128x64 fakeram7_64x28
# the functional mode drives the flow
SDC_bioko_dce := constraints/bioko_dce.func.sdc
# the stage of the partition that the top takes its views from: the routed
# partition; continuous integration places the top on the placed one
DE_ABSTRACT_STAGE ?= final
