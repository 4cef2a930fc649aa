.PHONY: units top top-long

units:
	bash run.sh units

top:
	bash run.sh top

top-long:
	bash run.sh top-long
