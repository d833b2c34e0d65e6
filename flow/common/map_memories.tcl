# Arrays that the RTL writes become flops here, before Yosys's memory passes can widen
# them into longer words, so that the flops keep the RTL's names and indices and
# sign-off's register matching can pair them. Read-only tables stay as they are.
yosys proc
yosys memory_collect
yosys memory_map t:\$mem_v2 r:WR_PORTS>0
