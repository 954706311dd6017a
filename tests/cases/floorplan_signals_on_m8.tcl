# Bad input for the floorplan check: routing settings that let signals onto M8
set max_routing_layer M8
