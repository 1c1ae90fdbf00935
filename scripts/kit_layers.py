import re
import xml.etree.ElementTree as ElementTree

# a routing metal or via from M1 up, by the material part of the kit's layer name
ROUTING = re.compile(r"[MV][1-9][0-9]*")


class LayerMapError(Exception):
    pass


def parse_layer(text):
    match = re.fullmatch(r"\s*(\d+)\s*/\s*(\d+)\s*", text)
    if match is None:
        raise LayerMapError(f"no layer/datatype in {text!r}")
    return int(match.group(1)), int(match.group(2))


def material(name):
    return re.split(r"[\s.]+", name.strip())[0]


class LayerMap:
    def __init__(self):
        self.names = {}
        self.sources = {}

    def add(self, key, name, source):
        if name and name not in self.names.setdefault(key, []):
            self.names[key].append(name)
            self.sources.setdefault(key, []).append(source)

    def known(self, key):
        return key in self.names

    def name(self, key):
        return self.names[key][0] if key in self.names else "unknown"

    def mask(self, key):
        return material(self.name(key))

    def is_routing(self, key):
        return bool(ROUTING.fullmatch(self.mask(key)))

    def check(self):
        for key, names in self.names.items():
            kinds = {bool(ROUTING.fullmatch(material(name))) for name in names}
            if len(kinds) > 1:
                raise LayerMapError(f"layer {key[0]}/{key[1]} is named both as a routing layer and not: "
                                    + ", ".join(names))
        if not any(self.is_routing(key) for key in self.names):
            raise LayerMapError("the layer map names no routing metal or via")
        if all(self.is_routing(key) for key in self.names):
            raise LayerMapError("the layer map names no base layer")


def read_layer_map(properties_path, technology_path=None, declared=()):
    layers = LayerMap()

    # layer properties, named like "19   / 0     M1 drawing"
    try:
        root = ElementTree.parse(properties_path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        raise LayerMapError(f"cannot read {properties_path}: {error}")
    for entry in root.iter("properties"):
        source = (entry.findtext("source") or "").strip()
        match = re.fullmatch(r"(\d+)/(\d+)(@\d+)?", source)
        if match is None:
            continue
        label = re.sub(r"^\d+\s*/\s*\d+\s+", "", (entry.findtext("name") or "").strip())
        layers.add((int(match.group(1)), int(match.group(2))), label, properties_path)

    # the technology's LEF/DEF layer map, entries like 'M1.PIN : 19/251'
    if technology_path:
        try:
            root = ElementTree.parse(technology_path).getroot()
        except (OSError, ElementTree.ParseError) as error:
            raise LayerMapError(f"cannot read {technology_path}: {error}")
        for node in root.iter("layer-map"):
            for name, layer, datatype in re.findall(r"'\s*([^':]+?)\s*:\s*(\d+)/(\d+)\s*'", node.text or ""):
                layers.add((int(layer), int(datatype)), name, technology_path)

    for text in declared:
        number, _, name = text.partition("=")
        if not name.strip():
            raise LayerMapError(f"declared layer {text!r} has no name")
        layers.add(parse_layer(number), name.strip(), "declared")

    if not layers.names:
        raise LayerMapError(f"no layer named in {properties_path}")
    layers.check()
    return layers
