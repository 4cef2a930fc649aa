.PHONY: units mutants top top-core top-long

units:
	bash run.sh units

mutants:
	bash run.sh mutants

top:
	bash run.sh top

top-core:
	bash run.sh top-core

top-long:
	bash run.sh top-long
