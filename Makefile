# Iligan-LDV: test, implementation and sign-off
SIGNOFF_CONFIG = signoff/ldv_top.toml
PLACED = build/ldv_top/placed.odb
JOBS ?= 8

.PHONY: test function place early check cases signoff final views own-checks proofs clean

# The test command of CI
test: function place early check

function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage -j $(JOBS) --out build/signoff/function

place:
	$(MAKE) -C flow place NUM_CORES=$(JOBS)

early: place
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED) -j $(JOBS) --out build/signoff/early

check: place
	$(MAKE) -C flow check

# Test cases, generated from the reference model
cases:
	python3 tests/gen_cases.py

# Every stage to GDS, then the whole sign-off run and our own checks
RESULTS = build/flow/results/ihp-sg13g2/ldv_top/eco
FINAL_NETLIST = build/ldv_top/final.v

# The sign-off run writes its figures to runs/signoff.csv (--record). The
# own checks run whatever the sign-off run gives, and the target fails
# if either does.
signoff: final views
	status=0; \
	signoff run $(SIGNOFF_CONFIG) -j $(JOBS) --record --out build/signoff/ldv_top || status=1; \
	$(MAKE) own-checks || status=1; \
	exit $$status

# The routed database and its ECO, which writes the final database and GDS
final:
	$(MAKE) -C flow eco NUM_CORES=$(JOBS)

# Hand-off views from the final database. The sign-off run compares the
# committed LEF and Liberty in views/ with these.
views: final
	scripts/views/write_views.sh $(RESULTS)/6_final.odb $(RESULTS)/6_final.gds build/views

$(FINAL_NETLIST): $(RESULTS)/6_final.odb
	mkdir -p $(dir $@)
	ODB=$< OUT=$@ openroad -no_init -exit scripts/write_netlist.tcl

own-checks: $(FINAL_NETLIST)
	$(MAKE) -C flow check
	scripts/scan_shift_check.sh $(FINAL_NETLIST)
	scripts/reset_x_check.sh $(FINAL_NETLIST)
	klayout -b -r scripts/tm2_check.py -rd gds_file=$(RESULTS)/6_final.gds
	ODB=$(RESULTS)/6_final.odb SDC=flow/ldv_top.func.sdc TABLE=build/ldv_top/acc_paths.rst \
	SPEF=build/signoff/ldv_top/parasitics/slow_1p08V_125C.spef \
	openroad -no_init -threads 4 -exit scripts/acc_paths.tcl
	python3 scripts/latency.py build/signoff/ldv_top
	ODB=$(RESULTS)/6_final.odb openroad -no_init -threads 4 -exit scripts/sram_nets.tcl
	for corner in slow:slow_1p08V_125C typ:typ_1p20V_25C fast:fast_1p32V_m40C; do \
	    ODB=$(RESULTS)/6_final.odb SDC=flow/ldv_top.func.sdc CORNER=$${corner%%:*} \
	    SPEF=build/signoff/ldv_top/parasitics/$${corner#*:}.spef \
	    openroad -no_init -threads 4 -exit scripts/sram_lead.tcl || exit 1; \
	done
	ODB=$(RESULTS)/6_final.odb SPEF=build/signoff/ldv_top/parasitics/slow_1p08V_125C.spef \
	openroad -no_init -threads 2 -exit scripts/sram_inputs.tcl
	rm -f build/ldv_top/port_slacks.txt
	for mode in func shift; do \
	    for corner in slow:slow_1p08V_125C typ:typ_1p20V_25C fast:fast_1p32V_m40C; do \
	        ODB=$(RESULTS)/6_final.odb CORNER=$${corner%%:*} MODE=$$mode \
	        SPEF=build/signoff/ldv_top/parasitics/$${corner#*:}.spef \
	        SDCS="view=build/views/ldv_top.$$mode.sdc flow=flow/ldv_top.$$mode.sdc" \
	        openroad -no_init -threads 2 -exit scripts/views/port_slacks.tcl >> build/ldv_top/port_slacks.txt \
	            || { cat build/ldv_top/port_slacks.txt; exit 1; }; \
	    done; \
	done
	cat build/ldv_top/port_slacks.txt

# Equivalence proofs for the surviving mutants (smtbmc with z3), outside CI
proofs:
	formal/run.sh $(abspath build/formal)

clean:
	rm -rf build/flow build/ldv_top build/signoff build/formal
