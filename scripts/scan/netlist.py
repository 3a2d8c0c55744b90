# Scan netlist tracing
import odb

CLOCK_GATE_PREFIXES = ('sg13g2_slgcp', 'sg13g2_lgcp')
TIE_PREFIX = 'sg13g2_tie'


def driver(net):
    """The output iterm or input port that drives a net."""
    if net is None:
        return None
    for bterm in net.getBTerms():
        if bterm.getIoType() == 'INPUT':
            return bterm
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def clock_source(iterm):
    """Trace a clock pin back through buffers, inverters and gates to a port: (port, inverted)."""
    inverted = False
    net = iterm.getNet()
    for _ in range(64):
        source = driver(net)
        if source is None:
            return None, inverted
        if isinstance(source, odb.dbBTerm):
            return source.getName(), inverted
        instance = source.getInst()
        name = instance.getMaster().getName()
        if name.startswith(CLOCK_GATE_PREFIXES):
            net = instance.findITerm('CLK').getNet()
            continue
        inputs = [term for term in instance.getITerms() if term.isInputSignal()]
        if len(inputs) != 1:
            return None, inverted
        if '_inv' in name:
            inverted = not inverted
        net = inputs[0].getNet()
    return None, inverted


def data_source(iterm):
    """Trace a data pin back through buffers to the driving flop or port."""
    net = iterm.getNet()
    for _ in range(16):
        source = driver(net)
        if source is None or isinstance(source, odb.dbBTerm):
            return source
        instance = source.getInst()
        inputs = [term for term in instance.getITerms() if term.isInputSignal()]
        if instance.findITerm('SCD') is not None or len(inputs) != 1 or '_buf' not in instance.getMaster().getName():
            return source
        net = inputs[0].getNet()
    return None



def clock_domains(block):
    """Scan flops keyed by (clock port, edge)."""
    domains = {}
    for instance in block.getInsts():
        if instance.findITerm('SCD') is None:
            continue
        port, inverted = clock_source(instance.findITerm('CLK'))
        domains.setdefault((port, 'fall' if inverted else 'rise'), []).append(instance)
    return domains


def first_stages(domains, async_ports):
    """Names of flops that are a synchronizer's first stage."""
    domain_of = {}
    for (port, _), members in domains.items():
        for instance in members:
            domain_of[instance.getName()] = port
    found = set()
    for (port, _), members in domains.items():
        for instance in members:
            source = data_source(instance.findITerm('D'))
            reset = instance.findITerm('RESET_B')
            reset_source = data_source(reset) if reset is not None else None
            if isinstance(source, odb.dbBTerm) and source.getName() in async_ports:
                found.add(instance.getName())
            elif isinstance(source, odb.dbITerm) and domain_of.get(source.getInst().getName(), port) != port:
                found.add(instance.getName())
            elif isinstance(source, odb.dbITerm) and source.getInst().getMaster().getName().startswith(TIE_PREFIX) \
                    and isinstance(reset_source, odb.dbBTerm) and reset_source.getName() in async_ports:
                found.add(instance.getName())
    return found
