from .address import meta_bit, meta_element, pair_half, with_pair_half
from .fields import PLANES


class MetadataState:
    """Metadata elements as memory holds them, keyed by element address in 8-byte units."""

    def __init__(self, memory=None):
        self.elements = dict(memory or {})

    def element(self, address):
        return self.elements.get(address, 0)

    def is_written(self, quad, plane, desc):
        value = self.element(meta_element(quad, plane, desc))
        return (value >> meta_bit(quad)) & 1 == 1

    def clear_bit(self, quad, plane, desc):
        return 0 if self.is_written(quad, plane, desc) else 1

    def record_write(self, quad, plane, desc):
        address = meta_element(quad, plane, desc)
        self.elements[address] = self.element(address) | (1 << meta_bit(quad))

    def write_half(self, element_address, pair, half):
        self.elements[element_address] = with_pair_half(self.element(element_address), pair, half)

    def half(self, element_address, pair):
        return pair_half(self.element(element_address), pair)

    def apply(self, quad, desc):
        """Takes one quad in slice order and returns {plane: clear bit} for a read."""
        clear = {}
        for plane in PLANES:
            if not quad.has_plane(plane):
                continue
            if quad.write:
                self.record_write(quad, plane, desc)
            else:
                clear[plane] = self.clear_bit(quad, plane, desc)
        return clear
