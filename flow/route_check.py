# nextpnr --post-route script: fail when a net with loads has no routing. nextpnr 0.11 can skip a
# promoted global net in its global router and still finish without an error.
unrouted = []
for name, net in ctx.nets:
    if net.driver.cell is None:
        continue
    loads = 0
    for user in net.users:
        loads += 1
    wires = 0
    for wire, pip in net.wires:
        wires += 1
    if loads and not wires:
        unrouted.append(name)

for name in sorted(unrouted):
    print(f"route_check: FAULT net {name} has loads but no routing")
print(f"route_check: {len(unrouted)} unrouted nets")
if unrouted:
    raise RuntimeError("unrouted nets")
