"""DEF and LEF reading for the metal-only change"""

import re


def unescape(name):
    return name.replace('\\', '')


def read_lef(paths):
    """Return {macro: {'size': (w, h), 'pins': {pin: (direction, [(layer, rect)])}}} in DEF units of 1/1000 um"""
    macros = {}
    for path in paths:
        macro = pin = layer = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == 'MACRO':
                macro = {'size': (0, 0), 'pins': {}}
                macros[words[1]] = macro
            elif macro is None:
                continue
            elif words[0] == 'SIZE':
                macro['size'] = (round(float(words[1]) * 1000), round(float(words[3]) * 1000))
            elif words[0] == 'PIN':
                pin = [None, []]
                macro['pins'][words[1]] = pin
            elif words[0] == 'DIRECTION' and pin is not None:
                pin[0] = words[1]
            elif words[0] == 'LAYER' and pin is not None:
                layer = words[1]
            elif words[0] == 'RECT' and pin is not None and layer:
                x0, y0, x1, y1 = (round(float(value) * 1000) for value in words[1:5])
                pin[1].append((layer, (x0, y0, x1, y1)))
            elif words[0] == 'END' and len(words) > 1 and pin is not None and words[1] in macro['pins']:
                pin = None
                layer = None
    return macros


def transform(rect, origin, orient, size):
    """Place a macro-relative rectangle"""
    x0, y0, x1, y1 = rect
    width, height = size
    ox, oy = origin
    if orient == 'N':
        box = (x0, y0, x1, y1)
    elif orient == 'FS':
        box = (x0, height - y1, x1, height - y0)
    elif orient == 'S':
        box = (width - x1, height - y1, width - x0, height - y0)
    elif orient == 'FN':
        box = (width - x1, y0, width - x0, y1)
    else:
        raise ValueError(f'orientation {orient} is not handled')
    return (box[0] + ox, box[1] + oy, box[2] + ox, box[3] + oy)


class Def:
    """Components, pins and nets of a DEF, with each net's text kept as written"""

    def __init__(self, path):
        self.path = path
        self.lines = open(path).read().split('\n')
        self.components = {}
        self.nets = {}
        self.order = []
        section = None
        index = 0
        while index < len(self.lines):
            line = self.lines[index]
            if line.startswith('COMPONENTS '):
                section = 'components'
            elif line.startswith('NETS '):
                section = 'nets'
                self.nets_start = index
            elif line.startswith('END NETS'):
                self.nets_end = index
                section = None
            elif line.startswith('END COMPONENTS'):
                section = None
            elif line.startswith('DIEAREA'):
                numbers = [int(value) for value in re.findall(r'-?\d+', line)]
                self.die = tuple(numbers[:4])
            elif section == 'components' and line.lstrip().startswith('- '):
                words = line.split()
                name, master = unescape(words[1]), words[2]
                if 'PLACED' in words or 'FIXED' in words:
                    at = words.index('(')
                    self.components[name] = (master, (int(words[at + 1]), int(words[at + 2])), words[at + 4])
                else:
                    self.components[name] = (master, None, None)
            elif section == 'nets' and line.lstrip().startswith('- '):
                start = index
                while not self.lines[index].rstrip().endswith(';'):
                    index += 1
                text = '\n'.join(self.lines[start:index + 1])
                name = unescape(line.split()[1])
                self.nets[name] = text
                self.order.append(name)
            index += 1

    def connections(self, net):
        """Pins of a net as (instance, pin), with PIN for a port"""
        text = self.nets[net]
        header = text.split('+')[0]
        return [(unescape(instance), pin) for instance, pin in re.findall(r'\(\s*(\S+)\s+(\S+)\s*\)', header)]

    def routing(self, net):
        """The net's routing statements as lists of words"""
        text = self.nets[net]
        match = re.search(r'\+\s*ROUTED\s(.*?)(;\s*$|\+\s*(?!ROUTED)[A-Z]+\s)', text, re.S)
        if not match:
            return []
        body = match.group(1)
        return [part.split() for part in re.split(r'\bNEW\b', body) if part.strip()]

    def write(self, path, nets):
        """Write the DEF with the nets given as {name: text}, new ones at the end"""
        out = self.lines[:self.nets_start]
        names = [name for name in self.order if name in nets] + [name for name in nets if name not in self.nets]
        out.append(f'NETS {len(names)} ;')
        for name in names:
            out.append(nets[name])
        out.extend(self.lines[self.nets_end:])
        open(path, 'w').write('\n'.join(out))


def escape(name):
    return re.sub(r'([\[\]])', r'\\\1', name)


def via_layers(vias, name):
    """Bottom and top routing layers of a via by its name"""
    if name in vias:
        return vias[name]
    match = re.match(r'(?i)via(\d)', name)
    if match:
        level = int(match.group(1))
        return (f'Metal{level}', f'Metal{level + 1}')
    if name.lower().startswith('topvia1'):
        return ('Metal5', 'TopMetal1')
    if name.lower().startswith('topvia2'):
        return ('TopMetal1', 'TopMetal2')
    raise ValueError(f'via {name} has unknown layers')


HIGH_LAYERS = ('Via3', 'Metal4', 'Via4', 'Metal5', 'TopVia1', 'TopMetal1', 'TopVia2', 'TopMetal2')


def high_shapes(statements):
    """Count the shapes of a routing on Via3 and the layers above"""
    count = 0
    for words in statements:
        layer = words[0]
        vias = [word for word in words[1:] if re.match(r'(?i)(top)?via', word)]
        if layer in HIGH_LAYERS[1:] and layer != 'Metal3':
            count += 1
            continue
        for via in vias:
            bottom, _ = via_layers({}, via)
            if bottom not in ('Metal1', 'Metal2'):
                count += 1
    return count
