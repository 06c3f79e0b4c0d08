# views of the ECO's database, or with STAGE=route of the routed one before it
STAGE ?= final
VIEWS := $(RUN_DIR)/views
ABSTRACT_VIEWS := $(VIEWS)/$(DESIGN).lef $(VIEWS)/$(DESIGN).v $(VIEWS)/$(DESIGN)_power.v
CORNER_VIEWS := $(foreach corner,ss ff,$(VIEWS)/$(DESIGN)_$(corner).lib $(VIEWS)/$(DESIGN)_$(corner).spef)
SDC_VIEWS := $(VIEWS)/$(DESIGN)_func.sdc $(VIEWS)/$(DESIGN)_shift.sdc
COMMITTED_VIEWS := $(DESIGN).lef $(DESIGN)_ss.lib $(DESIGN)_ff.lib
PIN_TABLES := doc/pins_south.rst doc/pins_north.rst doc/pins_west.rst
ODB_PYTHON := openroad -python -no_init -no_splash -exit

.PHONY: gds views views-commit pin-tables final-picture congestion-picture

# the stamp is kept, or make would take it for an intermediate file
.PRECIOUS: $(RUN_DIR)/gds_%.hash $(RUN_DIR)/picture_%.hash

# gds, of the ECO's database or, as route.gds, of the routed one before it
$(RUN_DIR)/gds_%.hash: $(RUN_DIR)/%.odb FORCE
	$(call stamp,$< flow/gds.sh,)

$(RUN_DIR)/%.gds: $(RUN_DIR)/gds_%.hash
	flow/gds.sh $(RUN_DIR)/$*.odb $@
	flow/checks/no_256x256.sh $@

# abstract, netlists, parasitics and timing models
$(RUN_DIR)/views.hash: $(RUN_DIR)/$(STAGE).odb FORCE
	$(call stamp,$< flow/views.tcl flow/config.tcl flow/settings.tcl $(SDC_FUNC),)

$(ABSTRACT_VIEWS) &: $(RUN_DIR)/views.hash
	VIEW=abstract VIEW_STAGE=$(STAGE) $(OPENROAD) -log $(LOG)/views_abstract.log flow/views.tcl

$(VIEWS)/$(DESIGN)_%.lib $(VIEWS)/$(DESIGN)_%.spef: $(RUN_DIR)/views.hash
	VIEW=$* VIEW_STAGE=$(STAGE) $(OPENROAD) -log $(LOG)/views_$*.log flow/views.tcl

# abstract against the database
$(VIEWS)/abstract_check.txt: $(RUN_DIR)/$(STAGE).odb $(VIEWS)/$(DESIGN).lef flow/checks/abstract.py
	$(ODB_PYTHON) flow/checks/abstract.py $(RUN_DIR)/$(STAGE).odb $(VIEWS)/$(DESIGN).lef > $(LOG)/check_abstract.log 2>&1 \
	  || { grep -v -e '^\[' -e '^swig' $(LOG)/check_abstract.log; exit 1; }
	grep -v -e '^\[' -e '^swig' $(LOG)/check_abstract.log > $@

# pin orders for the neighbors, checked against the order files and the abstract
$(PIN_TABLES) &: $(RUN_DIR)/$(STAGE).odb $(VIEWS)/$(DESIGN).lef flow/pins/tables.py flow/pins/south.txt flow/pins/north.txt
	$(ODB_PYTHON) flow/pins/tables.py $(RUN_DIR)/$(STAGE).odb $(VIEWS)/$(DESIGN).lef flow/pins/south.txt flow/pins/north.txt doc

# constraints by mode
$(VIEWS)/$(DESIGN)_func.sdc: $(SDC_FUNC)
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS)/$(DESIGN)_shift.sdc: $(SDC_SHIFT)
	@mkdir -p $(@D)
	cp $< $@

# layout picture of a stage's database, final.png of the ECO's
$(RUN_DIR)/picture_%.hash: $(RUN_DIR)/%.odb FORCE
	$(call stamp,$< flow/final_picture.tcl,)

$(RUN_DIR)/%.png: $(RUN_DIR)/picture_%.hash
	PICTURE_STAGE=$* QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -gui -log $(LOG)/picture_$*.log flow/final_picture.tcl
	convert $(RUN_DIR)/$*_full.png -resize 1000x -colors 16 $@
	rm $(RUN_DIR)/$*_full.png

# congestion map of the global route
$(RUN_DIR)/congestion_picture.hash: $(RUN_DIR)/groute.odb FORCE
	$(call stamp,$< flow/congestion_picture.tcl flow/late_settings.tcl flow/route_settings.tcl,)

$(RUN_DIR)/congestion.png: $(RUN_DIR)/congestion_picture.hash
	QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -gui -threads 4 -log $(LOG)/congestion_picture.log flow/congestion_picture.tcl
	convert $(RUN_DIR)/congestion_full.png -resize 1000x -colors 32 $@
	rm $(RUN_DIR)/congestion_full.png

gds: $(RUN_DIR)/$(STAGE).gds
views: $(RUN_DIR)/$(STAGE).gds $(ABSTRACT_VIEWS) $(VIEWS)/abstract_check.txt $(CORNER_VIEWS) $(SDC_VIEWS)
pin-tables: $(PIN_TABLES)

# committed copies of the abstract and the timing models, which sign-off
# compares with the built ones
views-commit: $(addprefix $(VIEWS)/,$(COMMITTED_VIEWS)) $(VIEWS)/abstract_check.txt $(PIN_TABLES)
	@mkdir -p views
	cp $(addprefix $(VIEWS)/,$(COMMITTED_VIEWS)) views/
final-picture: $(RUN_DIR)/final.png
congestion-picture: $(RUN_DIR)/congestion.png
