# ROUTER OPTIONS OF THE METAL-ONLY CHANGE
# Read by the release 1.2 route stage only, so that the stages of 1.0 and 1.1 keep their inputs.

# The detailed router cures antennas with metal jumpers alone and adds no cell.
set ::antenna_jumper_options {-bridge_antennas}
