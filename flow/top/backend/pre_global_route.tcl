# Global-route layers and reserves of the top
#
# The antenna repair after global routing, and the ECO's, judge each net
# into a slice by the antenna figures of the slice's abstract: the gate area
# behind each input and the diffusion area behind each output and behind
# each input that has a diode inside the slice (check_pin_antennas.py checks
# those figures against the routed slice). So no diode is put at the slice
# pins beforehand; repair puts one only where a net breaks the rule.

source [file join [file dirname [info script]] routing_layers.tcl]
