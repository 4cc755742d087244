import struct

from .errors import HostError

MEMORY_BYTES = 32768
MEMORY_WORDS = MEMORY_BYTES // 4
ELF_MAGIC = b"\x7fELF"
RISCV = 243
PT_LOAD = 1


class ImageError(HostError):
    pass


def load_image(path):
    """Return the 8,192 memory words of a hex image or an ELF file, unused words zero."""
    with open(path, "rb") as image_file:
        data = image_file.read()
    if data.startswith(ELF_MAGIC):
        return words_from_elf(data, path)
    return words_from_hex(data.decode("ascii", errors="replace"), path)


def words_from_hex(text, path="image"):
    words = [0] * MEMORY_WORDS
    address = 0
    for number, line in enumerate(text.splitlines(), 1):
        line = line.split("//", 1)[0].strip()
        if not line:
            continue
        for token in line.split():
            try:
                if token.startswith("@"):
                    address = int(token[1:], 16)
                    continue
                value = int(token, 16)
            except ValueError:
                raise ImageError(f"{path}:{number}: {token!r} is not a hex word") from None
            if value >> 32:
                raise ImageError(f"{path}:{number}: {token} is wider than 32 bits")
            if address >= MEMORY_WORDS:
                raise ImageError(f"{path}:{number}: word {address} lies outside the 32 KB memory")
            words[address] = value
            address += 1
    return words


def words_from_elf(data, path="image"):
    if len(data) < 52 or data[4] != 1 or data[5] != 1:
        raise ImageError(f"{path}: not a 32-bit little-endian ELF file")
    machine, = struct.unpack_from("<H", data, 18)
    if machine != RISCV:
        raise ImageError(f"{path}: not a RISC-V ELF file")
    header_offset, = struct.unpack_from("<I", data, 28)
    header_size, header_count = struct.unpack_from("<HH", data, 42)

    memory = bytearray(MEMORY_BYTES)
    loaded = 0
    for index in range(header_count):
        kind, offset, _, address, size, _, _, _ = struct.unpack_from(
            "<8I", data, header_offset + index * header_size)
        if kind != PT_LOAD or size == 0:
            continue
        if address + size > MEMORY_BYTES:
            raise ImageError(f"{path}: segment at {address:#010x} of {size} bytes lies outside the memory")
        memory[address:address + size] = data[offset:offset + size]
        loaded += 1
    if not loaded:
        raise ImageError(f"{path}: no loadable segment")
    return [word for word, in struct.iter_unpack("<I", memory)]
