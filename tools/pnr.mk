# Place and route tool and its command line
PNR ?= laypnr
PNR_THREADS := 8
PNR_FLAGS := -threads $(PNR_THREADS) -no_init -no_splash -exit
PNR_RUN = $(PNR) $(PNR_FLAGS)
# Timer of the flat timing checks, which link the array from its netlists and Liberty
PNR_TIMER_RUN = $(PNR) -threads 4 -no_init -no_splash -exit

# Layout viewer for pictures, which the router cannot draw
LAYOUT_VIEWER ?= openroad
LAYOUT_VIEWER_RUN = QT_QPA_PLATFORM=offscreen $(LAYOUT_VIEWER) -no_init -no_splash -exit

PYTHON ?= python3
