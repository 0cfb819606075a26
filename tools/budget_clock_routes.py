CLOCK_SINKS = ("IOLOGIC", "SIOLOGIC", "ECLKSYNC", "CLKDIV", "DCC")

for name, net in ctx.nets:
    for user in net.users:
        if not any(kind in user.cell.type for kind in CLOCK_SINKS):
            continue
        if user.port not in ("CLK", "ECLK", "ECLKI", "CLKI"):
            continue
        delay = ctx.getDelayNS(ctx.getNetinfoRouteDelay(net, user))
        print(f"clock route {name} to {user.cell.name} {user.cell.type}.{user.port}: {delay:.3f} ns")
