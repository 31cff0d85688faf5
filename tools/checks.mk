# simulator for the check benches, four states from X, at most four threads
CHECK_SIM = poppy sim --threads 4 --build-threads 4

# $(call check-sim,TOP,FILES,INCLUDE_DIRS) runs a bench on RTL
check-sim = $(CHECK_SIM) --top $(1) $(addprefix +incdir+,$(3)) $(2)

# $(call check-sim-cells,TOP,FILES,INCLUDE_DIRS) runs a bench on a netlist with the kit's cell models
check-sim-cells = $(CHECK_SIM) -nospecify --top $(1) $(addprefix +incdir+,$(3)) $(2)

# layout tool for netlists and reports of a database
CHECK_LAYOUT = laypnr -threads 4 -no_init -exit
