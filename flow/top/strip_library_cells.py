import pya

# Library cells are emptied but kept, so that the block's instances of them stay in place
libraries = set()
for path in library_files.split():
    library = pya.Layout()
    library.read(path)
    libraries.update(cell.name for cell in library.each_cell())

block = pya.Layout()
block.read(block_file)
emptied = 0
for cell in block.each_cell():
    if cell.name in libraries:
        cell.clear()
        emptied += 1
block.write(out_file)
print(f"[INFO] {emptied} library cells emptied in {block_file}")
