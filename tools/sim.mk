# FOUR-STATE SIMULATION
# Every register and net starts at X, and the cells' specify blocks are left out. $(1) is the top
# module and $(2) the include folders; the sources follow the call.
SIM_FOURSTATE = poppy sim --timescale 1ns/1ps -nospecify --threads 4 --top $(1) $(addprefix -I ,$(2))
