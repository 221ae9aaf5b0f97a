# SIMULATOR
# Four-state, compiled and run in one call; a $error or a failed assertion makes it exit non-zero.
SIM_THREADS ?= 2

# $(call simulate,TOP,SOURCES AND PLUSARGS,LIBRARY FILES,SEARCHED FOLDERS)
# Library files and searched folders give only the modules that are used, by file name in a folder.
# Cell models run without their timing blocks, so netlists run at zero delay.
simulate = poppy sim --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) --timescale 1ps/1ps \
    --top $(1) $(2) $(addprefix -v ,$(3)) $(addprefix -y ,$(4)) +libext+.sv -nospecify
