# Naiad-RX reference model
