# simulator and timer of the project's own checks, used by checks/checks.mk

# four-state simulation of a testbench: files, top, further arguments
check_sim = TMPDIR=/tmp poppy sim --threads 1 $(1) --top $(2) $(3)

# a netlist with the kit's cell models, without their timing
check_gate_sim = TMPDIR=/tmp poppy sim --threads 1 -nospecify $(1) --top $(2) $(3)

# a parameter of the testbench's top
check_sim_parameter = -G$(1)=$(2)

# timing session on a script, with four threads so that runs repeat
check_sta = TMPDIR=/tmp laypnr -threads 4 -exit $(1)
