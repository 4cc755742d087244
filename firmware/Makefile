CROSS ?= riscv64-unknown-elf-
CC = $(CROSS)gcc
NM = $(CROSS)nm
SIZE = $(CROSS)size
BUILD ?= ../build/timing-model/firmware
IMAGE = ../rtl/cpu/firmware.hex

CFLAGS = -march=rv32im -mabi=ilp32 -Os -ffreestanding -fno-builtin -nostdlib \
         -Wall -Wextra -Werror -std=c99 -Isrc -ffunction-sections -fdata-sections

SOURCES = src/ptp_msg.c src/servo.c src/ptp_slave.c src/hal_rv32.c src/main.c src/string.c
OBJECTS = $(patsubst src/%.c,$(BUILD)/%.o,$(SOURCES)) $(BUILD)/start.o

.PHONY: all check image image-check lock-test-image clean

all: check

$(BUILD)/%.o: src/%.c src/*.h | $(BUILD)
	$(CC) $(CFLAGS) -c $< -o $@

$(BUILD)/start.o: src/start.S | $(BUILD)
	$(CC) -march=rv32im -mabi=ilp32 -c $< -o $@

$(BUILD):
	mkdir -p $@

# link.ld fails the link when the image and the stack reserve pass 32 KB, or when it has .data
$(BUILD)/firmware.elf: $(OBJECTS) link.ld
	$(CC) -march=rv32im -mabi=ilp32 -nostdlib -T link.ld -Wl,--gc-sections -Wl,--no-warn-rwx-segments -o $@ $(OBJECTS) -lgcc

check: $(BUILD)/firmware.elf
	$(SIZE) $<
	@end=$$($(NM) $< | awk '$$3 == "__bss_end" {print $$1}'); \
	stack=$$($(NM) $< | awk '$$3 == "STACK_BYTES" {print $$1}'); \
	if [ -z "$$end" ] || [ -z "$$stack" ]; then echo "FAIL: __bss_end or STACK_BYTES missing"; exit 1; fi; \
	echo "image and stack reserve: $$((0x$$end + 0x$$stack)) of 32768 bytes"; \
	echo "PASS: rv32im image links"

image: $(BUILD)/firmware.elf
	python3 elf2hex.py $< $(IMAGE)

image-check: $(BUILD)/firmware.elf
	python3 elf2hex.py $< $(BUILD)/firmware.hex
	diff -q $(IMAGE) $(BUILD)/firmware.hex
	@echo "PASS: $(IMAGE) matches its generator"

# time constants 1,000 times shorter for the top-level lock test, one sample of 2 exchanges every
# 1 ms, also read by the model's loop_scaled; the image stays in BUILD, which must not hold
# objects of the default build
LOCK_TEST_DEFINES = $(shell cat lock_test.defs)

lock-test-image: CFLAGS += $(LOCK_TEST_DEFINES)
lock-test-image: $(BUILD)/firmware.elf
	python3 elf2hex.py $< $(BUILD)/firmware.hex

clean:
	rm -rf $(BUILD)
