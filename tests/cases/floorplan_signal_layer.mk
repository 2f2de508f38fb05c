# Signals allowed up to TopMetal1, which check_floorplan.py must refuse
export MAX_ROUTING_LAYER = TopMetal1
